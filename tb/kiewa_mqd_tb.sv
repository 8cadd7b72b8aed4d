// ----------------------------------------------------------------------------
// kiewa_mqd_tb.sv  Self-checking top-level testbench of Kiewa-MQD
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module kiewa_mqd_tb;

  // ==========================================================================
  // Sizes and codes, shared with model/gen_cases.py
  // ==========================================================================

  localparam int MAX_WORDS    = 16384;
  localparam int MAX_ITEMS    = 32768;
  localparam int MAX_REQUESTS = 1024;
  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_AHB      = 8192;
  localparam int GROUPS       = 256;

  localparam logic [23:0] MAGIC = 24'h4B4D51;

  localparam logic [7:0] OP_HEADER          = 8'h01;
  localparam logic [7:0] OP_WATCHDOG        = 8'h02;
  localparam logic [7:0] OP_SEND            = 8'h03;
  localparam logic [7:0] OP_WAIT_IN         = 8'h04;
  localparam logic [7:0] OP_WAIT_OUT        = 8'h05;
  localparam logic [7:0] OP_WAIT_RS         = 8'h06;
  localparam logic [7:0] OP_WAIT_CYCLES     = 8'h07;
  localparam logic [7:0] OP_WAIT_HCLK       = 8'h08;
  localparam logic [7:0] OP_WAIT_PS         = 8'h09;
  localparam logic [7:0] OP_AHB_WRITE       = 8'h0A;
  localparam logic [7:0] OP_AHB_READ        = 8'h0B;
  localparam logic [7:0] OP_AHB_SYNC        = 8'h0C;
  localparam logic [7:0] OP_WAIT_AHB_ADDR   = 8'h0D;
  localparam logic [7:0] OP_WAIT_AHB_DATA   = 8'h0E;
  localparam logic [7:0] OP_OUT_READY       = 8'h0F;
  localparam logic [7:0] OP_RS_READY        = 8'h10;
  localparam logic [7:0] OP_CORE_RESET      = 8'h11;
  localparam logic [7:0] OP_HCLK_RESET      = 8'h12;
  localparam logic [7:0] OP_CHECK_IN_TREADY = 8'h13;
  localparam logic [7:0] OP_CHECK_RS_VALID  = 8'h14;
  localparam logic [7:0] OP_WAIT_READY      = 8'h15;
  localparam logic [7:0] OP_FIGURES         = 8'h16;
  localparam logic [7:0] OP_STALL_START     = 8'h17;
  localparam logic [7:0] OP_STALL_REPORT    = 8'h18;
  localparam logic [7:0] OP_DONE            = 8'h19;
  localparam logic [7:0] OP_END             = 8'h1A;
  localparam logic [7:0] OP_OTHER_SLAVE     = 8'h1B;
  localparam logic [7:0] OP_RATE            = 8'h1C;
  localparam logic [7:0] OP_AHB_OTHER       = 8'h1D;
  localparam logic [7:0] OP_LATENCY_BOUND   = 8'h1E;
  localparam logic [7:0] OP_WAIT_HELD       = 8'h1F;
  localparam logic [7:0] OP_HRESETN_EDGE    = 8'h20;
  localparam logic [7:0] OP_CORE_PULSE      = 8'h21;

  localparam int READY_HIGH          = 0;
  localparam int READY_LOW           = 1;
  localparam int READY_RANDOM        = 2;
  localparam int READY_PERIODIC      = 3;
  localparam int READY_LOW_THEN_HIGH = 4;

  localparam int EXPECT_OKAY        = 0;
  localparam int EXPECT_ERROR       = 1;
  localparam int EXPECT_EITHER      = 2;
  localparam int EXPECT_ABORTED     = 3;
  localparam int EXPECT_OKAY_OR_CUT = 4;

  localparam int COMPARE_EXACT  = 0;
  localparam int COMPARE_RANGE  = 1;
  localparam int COMPARE_EITHER = 2;
  localparam int COMPARE_MASK   = 3;

  localparam logic [31:0] CONTINUE = 32'hFFFF_FFFF;

  // Cycles from an asynchronous reset assertion to quiet outputs, and the sweep.
  // A core reset is held for at least SHORT_RESET edges, so that the words it
  // cuts have left the output ports by the time it is released.
  localparam int RESET_EDGES  = 4;
  localparam int SHORT_RESET  = 3;
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_LIMIT  = 300;
  localparam int MIN_LATENCY  = 11;

  localparam real CORE_MHZ = 805.66;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  real core_period = 1.2412;
  real hclk_period = 4.0;

  logic clk_core = 1'b0;
  logic hclk     = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn    = 1'b0;

  logic [127:0] in_tdata   = '0;
  logic [15:0]  in_tkeep   = '0;
  logic         in_tlast   = 1'b0;
  logic         in_tuser   = 1'b0;
  logic         in_tvalid  = 1'b0;
  wire          in_tready;
  wire          rs_valid;
  logic         rs_ready   = 1'b1;
  wire  [7:0]   rs_session;
  wire  [63:0]  rs_first;
  wire  [63:0]  rs_last;
  logic         ahb_hsel   = 1'b0;
  logic [15:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [255:0] out_tdata;
  wire          out_tvalid;
  logic         out_tready = 1'b1;
  logic [287:0] pt_in      = '0;
  wire  [287:0] pt_out;
  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;
  wire  [7:0]   scan_out;

  // HREADY multiplexor: the slave of the current data phase drives the bus
  logic data_this       = 1'b0;
  logic other_hreadyout = 1'b1;
  assign ahb_hready = data_this ? ahb_hreadyout : other_hreadyout;

  kiewa_mqd dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .in_tdata      (in_tdata),
    .in_tkeep      (in_tkeep),
    .in_tlast      (in_tlast),
    .in_tuser      (in_tuser),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .rs_valid      (rs_valid),
    .rs_ready      (rs_ready),
    .rs_session    (rs_session),
    .rs_first      (rs_first),
    .rs_last       (rs_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .out_tdata     (out_tdata),
    .out_tvalid    (out_tvalid),
    .out_tready    (out_tready),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Stimulus and expected results
  // ==========================================================================

  // Record layouts are those written by model/gen_cases.py (Run.write)
  string test = "workload";
  string cases = "tests/cases";
  bit    trace = 1'b0;

  logic [127:0] command_mem [MAX_COMMANDS];
  logic [159:0] word_mem    [MAX_WORDS];
  logic [319:0] item_mem    [MAX_ITEMS];
  logic [159:0] request_mem [MAX_REQUESTS];

  int n_words    = 0;
  int n_items    = 0;
  int n_requests = 0;
  int n_commands = 0;
  longint watchdog = 64'd200000;
  int command_index = 0;
  logic [7:0] command_op = '0;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint cycle  = 0;
  longint hcycle = 0;
  bit     started = 1'b0;

  // Ingress
  int     send_limit = 0;
  bit     held_seen  = 1'b0;
  int     in_next    = 0;
  int     in_idle    = 0;
  bit     in_drop    = 1'b0;
  longint in_edge [MAX_WORDS];

  // Expected streams
  int     item_ptr    = 0;
  int     request_ptr = 0;
  longint item_edge [MAX_ITEMS];
  int     group_last [GROUPS];
  int     group_choice [GROUPS];

  // Previous sample, for the stream rules
  bit           prev_out_valid   = 1'b0;
  bit           prev_out_ready   = 1'b0;
  logic [255:0] prev_out_data    = '0;
  bit           prev_rs_valid    = 1'b0;
  bit           prev_rs_ready    = 1'b0;
  logic [135:0] prev_rs_data     = '0;
  bit           last_in_tready   = 1'b0;
  bit           last_rs_valid    = 1'b0;

  // Core reset windows
  bit     core_reset_active = 1'b1;
  longint reset_assert_cycle = 0;
  bit     sweep_active = 1'b0;
  longint release_cycle = 0;
  realtime release_time = 0.0;
  bit     accepted_since_release = 1'b0;
  bit     powering_up = 1'b1;

  // Ready patterns
  int out_mode = READY_HIGH;
  int out_first = 0;
  int out_second = 0;
  int out_count = 0;
  int rs_mode = READY_HIGH;
  int rs_first_param = 0;
  int rs_second_param = 0;
  int rs_count = 0;

  // Pass-through history
  logic [287:0] pt_history [4];

  // Figures
  int     figure_first = -1;
  int     figure_last  = -1;
  int     latency_min  = 1 << 30;
  int     latency_max  = 0;
  int     latency_count = 0;
  bit     stall_active = 1'b0;
  longint stall_offered = 0;
  longint stall_held    = 0;
  logic [31:0] range_before = '0;
  logic [31:0] range_last   = '0;

  // Output rate after out_tready has been low
  int     rate_first = -1;
  int     rate_last  = -1;
  bit     rate_open  = 1'b0;
  longint rate_start = 0;
  int     rate_words = 0;
  int     rate_lows  = 0;
  int     rate_periods = 0;
  bit     rate_ready_before = 1'b1;

  // AHB master
  logic [15:0] ahb_q_address [MAX_AHB];
  logic [2:0]  ahb_q_size    [MAX_AHB];
  bit          ahb_q_write   [MAX_AHB];
  bit          ahb_q_pipe    [MAX_AHB];
  bit          ahb_q_poll    [MAX_AHB];
  bit          ahb_q_other   [MAX_AHB];
  logic [31:0] ahb_q_data    [MAX_AHB];
  logic [31:0] ahb_q_first   [MAX_AHB];
  logic [31:0] ahb_q_second  [MAX_AHB];
  int          ahb_q_expect  [MAX_AHB];
  int          ahb_q_compare [MAX_AHB];
  int          ahb_q_group   [MAX_AHB];
  bit          ahb_q_in_reset [MAX_AHB];
  int          ahb_head = 0;
  int          ahb_tail = 0;
  int          ahb_address_op = -1;
  int          ahb_data_op = -1;
  int          ahb_done = 0;
  bit          ahb_last_response = 1'b0;
  logic [31:0] ahb_last_rdata = '0;
  bit          ahb_error_first = 1'b0;
  int          ahb_cut = 0;
  realtime     hresetn_fall = 0.0;

  // Other slave on the bus
  int          other_waits   = 0;
  bit          select_reset  = 1'b0;
  bit          select_next   = 1'b0;
  bit          other_address = 1'b0;
  bit          other_data    = 1'b0;
  int          other_left    = -1;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  bit failed = 1'b0;
  bit passed = 1'b0;

  // The first failure is reported and its caller is held until the run ends.
  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (core cycle %0d, hclk cycle %0d, command %0d op 0x%02h, time %0t)",
               test, reason, cycle, hcycle, command_index, command_op, $realtime);
      failed = 1'b1;
    end
    wait (!failed);
  endtask

  initial begin
    wait (failed);
    $finish;
  end

  function automatic string describe_entry(input logic [127:0] word);
    return $sformatf("series %0d status %0d last %0d bid %0d ask %0d sizes %0d/%0d valid %0d",
                     word[122:112], word[126:124], word[123], $signed(word[31:0]),
                     $signed(word[63:32]), word[87:64], word[111:88], word[127]);
  endfunction

  function automatic string describe_descriptor(input logic [255:0] word);
    return $sformatf("session %0d type 0x%02h count %0d seq %0d disposition %0d expected %0d (raw %064h)",
                     word[7:0], word[15:8], word[31:16], word[95:32], word[98:96], word[191:128], word);
  endfunction

  // ==========================================================================
  // Clock generators
  // ==========================================================================

  // A run may set its own clock ratio with +core_ns and +hclk_ns
  initial begin
    if (!$value$plusargs("core_ns=%f", core_period) && !$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.2412;
    end
    forever begin
      #(core_period / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    #(0.37);
    forever begin
      #(hclk_period / 2.0) hclk = ~hclk;
    end
  end

  // ==========================================================================
  // Output checks against the expected stream
  // ==========================================================================

  // Takes one expected item at item_ptr, with its alternatives
  task automatic take_item(input bit is_entry, input logic [255:0] data, input longint accept_edge);
    int          first;
    int          count;
    int          matched;
    logic [319:0] record;
    int          group;
    int          index;
    longint      latency;
    first = item_ptr;
    if (first >= n_items) begin
      fail($sformatf("output word beyond the expected stream: %064h", data));
    end
    record = item_mem[first];
    if (record[257]) begin
      fail("expected stream out of step");
    end
    count = 1;
    while (first + count < n_items && item_mem[first + count][257]) begin
      count++;
    end
    if (record[256] != is_entry) begin
      if (is_entry) begin
        fail($sformatf("item %0d: expected descriptor %s, got entry %s", first,
                       describe_descriptor(record[255:0]), describe_entry(data[127:0])));
      end else begin
        fail($sformatf("item %0d: expected entry %s, got descriptor %s", first,
                       describe_entry(record[127:0]), describe_descriptor(data)));
      end
    end
    matched = -1;
    for (int k = 0; k < count; k++) begin
      if (matched < 0) begin
        if (is_entry && item_mem[first + k][127:0] == data[127:0]) begin
          matched = k;
        end
        if (!is_entry && item_mem[first + k][255:0] == data) begin
          matched = k;
        end
      end
    end
    if (matched < 0) begin
      if (is_entry) begin
        fail($sformatf("item %0d: expected entry %s%s, got %s", first, describe_entry(record[127:0]),
                       count > 1 ? $sformatf(" or %0d other outcomes", count - 1) : "",
                       describe_entry(data[127:0])));
      end else begin
        fail($sformatf("item %0d: expected descriptor %s%s, got %s", first,
                       describe_descriptor(record[255:0]),
                       count > 1 ? $sformatf(" or %0d other outcomes", count - 1) : "",
                       describe_descriptor(data)));
      end
    end

    // Old and new outcomes of one write come in order
    group = int'(record[271:264]);
    if (group != 0) begin
      index = int'(item_mem[first + matched][279:272]);
      if (index < group_last[group]) begin
        fail($sformatf("item %0d: outcome %0d after outcome %0d of the same write", first, index,
                       group_last[group]));
      end
      group_last[group] = index;
    end

    // Causality and latency
    latency = accept_edge - in_edge[int'(record[311:288])];
    if (in_edge[int'(record[311:288])] < 0) begin
      fail($sformatf("item %0d left before its input word %0d was accepted", first, record[311:288]));
    end
    if (is_entry && latency < MIN_LATENCY) begin
      fail($sformatf("item %0d left %0d cycles after its last word, before C%0d", first, latency,
                     MIN_LATENCY));
    end
    if (record[258]) begin
      latency_count++;
      if (latency > latency_max) latency_max = int'(latency);
      if (latency < latency_min) latency_min = int'(latency);
    end
    item_edge[first] = accept_edge;
    item_ptr = first + count;
  endtask

  task automatic accept_output(input logic [255:0] data, input longint accept_edge);
    int first_item;
    first_item = item_ptr;
    if (trace) begin
      if (!data[127]) $display("TRACE %0d out descriptor session %0d seq %0d", accept_edge, data[7:0], data[95:32]);
      else $display("TRACE %0d out entries %0d %0s", accept_edge, data[122:112],
                    data[255] ? $sformatf("%0d", data[250:240]) : "-");
    end
    if (!data[127]) begin
      take_item(1'b0, data, accept_edge);
    end else begin
      take_item(1'b1, {128'b0, data[127:0]}, accept_edge);
      if (data[255]) begin
        take_item(1'b1, {128'b0, data[255:128]}, accept_edge);
      end else if (data[254:128] != '0) begin
        fail($sformatf("entry word with one entry has nonzero bits 254:128: %064h", data));
      end
    end
    if (first_item <= rate_first && rate_first < item_ptr) begin
      rate_open = 1'b1;
      rate_start = accept_edge;
      rate_words = 0;
      rate_lows = 0;
      rate_periods = 0;
    end
    if (rate_open) begin
      rate_words++;
    end
    if (rate_open && first_item <= rate_last && rate_last < item_ptr) begin
      rate_open = 1'b0;
      check_rate(accept_edge);
    end
  endtask

  // A read that meets a write of its bank waits one cycle, so each period of
  // out_tready low may cost one cycle beyond its own length, and no more.
  task automatic check_rate(input longint accept_edge);
    longint span;
    span = accept_edge - rate_start + 1;
    $display("NOTE output took %0d cycles for %0d words with %0d cycles of out_tready low in %0d periods",
             span, rate_words, rate_lows, rate_periods);
    if (span > rate_words + rate_lows + rate_periods) begin
      fail($sformatf("output lost %0d cycles beyond one after each period of out_tready low",
                     span - rate_words - rate_lows - rate_periods));
    end
  endtask

  task automatic accept_request(input longint accept_edge);
    logic [159:0] record;
    if (request_ptr >= n_requests) begin
      fail($sformatf("resend request beyond the expected list: session %0d first %0d last %0d",
                     rs_session, rs_first, rs_last));
    end
    record = request_mem[request_ptr];
    if (rs_session != record[135:128] || rs_first != record[127:64] || rs_last != record[63:0]) begin
      fail($sformatf("request %0d: expected session %0d first %0d last %0d, got session %0d first %0d last %0d",
                     request_ptr, record[135:128], record[127:64], record[63:0], rs_session, rs_first,
                     rs_last));
    end
    if (in_edge[int'(record[159:136])] < 0 || in_edge[int'(record[159:136])] >= accept_edge) begin
      fail($sformatf("request %0d left before its header was accepted", request_ptr));
    end
    request_ptr++;
  endtask

  // ==========================================================================
  // Core clock: drive a quarter period after the edge, sample at three quarters
  // ==========================================================================

  function automatic bit ready_pattern(input int mode, input int first, input int second, inout int count);
    bit value;
    case (mode)
      READY_HIGH:          value = 1'b1;
      READY_LOW:           value = 1'b0;
      READY_RANDOM:        value = ($urandom % 256) < first;
      READY_PERIODIC:      value = (count % (first + second)) >= first;
      READY_LOW_THEN_HIGH: value = count >= first;
      default:             value = 1'b1;
    endcase
    count++;
    return value;
  endfunction

  task automatic load_idle();
    if (in_next < n_words) begin
      in_idle = int'(word_mem[in_next][159:152]);
    end
  endtask

  task automatic drive_core();
    logic [159:0] word;

    // Ingress
    if (!in_drop && in_next < send_limit && in_next < n_words && in_idle > 0) begin
      in_idle--;
      in_tvalid = 1'b0;
    end else if (!in_drop && in_next < send_limit && in_next < n_words) begin
      word = word_mem[in_next];
      in_tdata  = word[127:0];
      in_tkeep  = word[143:128];
      in_tlast  = word[144];
      in_tuser  = word[145];
      in_tvalid = 1'b1;
    end else begin
      in_tvalid = 1'b0;
      in_tdata  = {$urandom, $urandom, $urandom, $urandom};
      in_tkeep  = 16'($urandom);
      in_tlast  = 1'($urandom);
      in_tuser  = 1'($urandom);
    end

    // Ready patterns
    out_tready = ready_pattern(out_mode, out_first, out_second, out_count);
    rs_ready = ready_pattern(rs_mode, rs_first_param, rs_second_param, rs_count);

    // Pass-through bus and scan inputs
    for (int k = 0; k < 9; k++) begin
      pt_in[32 * k +: 32] = $urandom;
    end
    pt_history[cycle % 4] = pt_in;
    scan_in = 8'($urandom);
  endtask

  task automatic sample_core();
    longint accept_edge;
    bit     quiet;
    bit     unknown;
    accept_edge = cycle + 1;
    quiet = core_reset_active && cycle >= reset_assert_cycle + RESET_EDGES;

    // Registers hold their power-up contents until the first reset has acted
    unknown = powering_up && !quiet;

    if (cycle > watchdog) begin
      fail("watchdog: the run did not finish");
    end

    // Pass-through keeps two cycles of latency through every reset
    if (cycle >= 4 && pt_out != pt_history[(cycle - 2) % 4]) begin
      fail($sformatf("pt_out %072h, expected %072h", pt_out, pt_history[(cycle - 2) % 4]));
    end

    // Reset and sweep
    if (quiet && (in_tready || out_tvalid || rs_valid)) begin
      fail($sformatf("core reset: in_tready %0d out_tvalid %0d rs_valid %0d, expected all low",
                     in_tready, out_tvalid, rs_valid));
    end
    if (sweep_active && cycle <= release_cycle + SWEEP_CYCLES && in_tready) begin
      fail($sformatf("in_tready high %0d cycles after the core reset, inside the sweep",
                     cycle - release_cycle));
    end
    if (sweep_active && cycle == release_cycle + READY_LIMIT) begin
      if (in_tvalid && !accepted_since_release) begin
        fail("in_tready still low long after the sweep");
      end
      sweep_active = 1'b0;
    end

    // Stream rules for held words
    if (!core_reset_active && !powering_up) begin
      if (prev_out_valid && !prev_out_ready && (!out_tvalid || out_tdata != prev_out_data)) begin
        fail("out_tvalid or out_tdata changed before the word moved");
      end
      if (prev_rs_valid && !prev_rs_ready &&
          (!rs_valid || {rs_session, rs_first, rs_last} != prev_rs_data)) begin
        fail("rs_valid or its request changed before the request moved");
      end
    end

    // Output
    if (rate_open && !out_tready) begin
      rate_lows++;
      if (rate_ready_before) rate_periods++;
    end
    rate_ready_before = out_tready;
    if (out_tvalid && !quiet && !unknown) begin
      if (item_ptr >= n_items) begin
        fail($sformatf("out_tvalid with no output expected: %064h", out_tdata));
      end
      if (in_edge[int'(item_mem[item_ptr][311:288])] < 0) begin
        fail($sformatf("out_tvalid before the input of item %0d was accepted: %064h", item_ptr,
                       out_tdata));
      end
      if (out_tready) begin
        accept_output(out_tdata, accept_edge);
      end
    end
    if (rs_valid && !quiet && !unknown) begin
      if (request_ptr >= n_requests) begin
        fail($sformatf("rs_valid with no request expected: session %0d first %0d last %0d",
                       rs_session, rs_first, rs_last));
      end
      if (in_edge[int'(request_mem[request_ptr][159:136])] < 0) begin
        fail($sformatf("rs_valid before the header of request %0d was accepted", request_ptr));
      end
      if (rs_ready) begin
        accept_request(accept_edge);
      end
    end
    prev_out_valid = out_tvalid;
    prev_out_ready = out_tready;
    prev_out_data  = out_tdata;
    prev_rs_valid  = rs_valid;
    prev_rs_ready  = rs_ready;
    prev_rs_data   = {rs_session, rs_first, rs_last};
    last_in_tready = in_tready;
    last_rs_valid  = rs_valid;

    // Ingress
    if (in_tvalid) begin
      if (stall_active) begin
        stall_offered++;
        if (!in_tready) stall_held++;
      end
      if (!in_tready) held_seen = 1'b1;
      if (!in_tready && word_mem[in_next][146]) begin
        fail($sformatf("input word %0d held in a run that must not stall", in_next));
      end
      if (in_tready) begin
        if (trace) $display("TRACE %0d in word %0d", accept_edge, in_next);
        in_edge[in_next] = accept_edge;
        in_next++;
        accepted_since_release = 1'b1;
        load_idle();
      end
    end
  endtask

  initial begin
    wait (started);
    forever begin
      @(posedge clk_core);
      cycle++;
      #(core_period * 0.25);
      drive_core();
      #(core_period * 0.5);
      sample_core();
    end
  end

  // ==========================================================================
  // AHB master: drive a quarter period after the edge, sample at three quarters
  // ==========================================================================

  task automatic ahb_complete(input int op, input bit response, input logic [31:0] rdata);
    int   group;
    int   choice;
    ahb_last_response = response;
    ahb_last_rdata = rdata;
    ahb_done++;
    if (ahb_q_poll[op]) return;
    if (ahb_q_in_reset[op] && rst_core_n) begin
      fail($sformatf("AHB %s 0x%04h ended after rst_core_n rose, expected its ERROR while the reset is low",
                     ahb_q_write[op] ? "write" : "read", ahb_q_address[op]));
    end
    case (ahb_q_expect[op])
      EXPECT_ABORTED:
        fail($sformatf("AHB access to 0x%04h completed, expected the reset to cut it", ahb_q_address[op]));
      EXPECT_OKAY, EXPECT_OKAY_OR_CUT:
        if (response) fail($sformatf("AHB %s 0x%04h size %0d: ERROR, expected OKAY",
                                     ahb_q_write[op] ? "write" : "read", ahb_q_address[op], ahb_q_size[op]));
      EXPECT_ERROR:
        if (!response) fail($sformatf("AHB %s 0x%04h size %0d: OKAY, expected ERROR",
                                      ahb_q_write[op] ? "write" : "read", ahb_q_address[op], ahb_q_size[op]));
      default: ;
    endcase
    if (ahb_q_write[op] || response) return;
    case (ahb_q_compare[op])
      COMPARE_EXACT:
        if (rdata != ahb_q_first[op])
          fail($sformatf("AHB read 0x%04h: 0x%08h, expected 0x%08h", ahb_q_address[op], rdata, ahb_q_first[op]));
      COMPARE_RANGE: begin
        if (rdata < ahb_q_first[op] || rdata > ahb_q_second[op])
          fail($sformatf("AHB read 0x%04h: %0d, expected %0d to %0d", ahb_q_address[op], rdata,
                         ahb_q_first[op], ahb_q_second[op]));
        $display("NOTE register 0x%04h reads %0d", ahb_q_address[op], rdata);
        range_before = range_last;
        range_last = rdata;
      end
      COMPARE_MASK:
        if ((rdata & ahb_q_second[op]) != ahb_q_first[op])
          fail($sformatf("AHB read 0x%04h: 0x%08h, expected 0x%08h under mask 0x%08h", ahb_q_address[op],
                         rdata, ahb_q_first[op], ahb_q_second[op]));
      COMPARE_EITHER: begin
        group = ahb_q_group[op];
        choice = rdata == ahb_q_first[op] ? 0 : rdata == ahb_q_second[op] ? 1 : -1;
        if (choice < 0)
          fail($sformatf("AHB read 0x%04h: 0x%08h, expected 0x%08h or 0x%08h", ahb_q_address[op], rdata,
                         ahb_q_first[op], ahb_q_second[op]));
        if (group_choice[group] >= 0 && group_choice[group] != choice)
          fail($sformatf("AHB read 0x%04h: 0x%08h mixes the old and the new row", ahb_q_address[op], rdata));
        group_choice[group] = choice;
      end
      default: ;
    endcase
  endtask

  task automatic ahb_abort(input int op);
    if (op >= 0 && !ahb_q_poll[op] && !ahb_q_other[op] && ahb_q_expect[op] != EXPECT_ABORTED &&
        ahb_q_expect[op] != EXPECT_OKAY_OR_CUT) begin
      fail($sformatf("AHB access to 0x%04h cut by hresetn, the run expected it to complete", ahb_q_address[op]));
    end
    if (op >= 0 && !ahb_q_poll[op] && !ahb_q_other[op]) ahb_cut++;
    if (op >= 0) ahb_done++;
  endtask

  task automatic drive_ahb();
    if (!hresetn) begin
      ahb_hsel        = 1'b0;
      ahb_htrans      = 2'b00;
      data_this       = select_reset;
      other_hreadyout = 1'b1;
      return;
    end

    // Multiplexor select and the other slave's response
    data_this = select_next;
    if (!other_data) begin
      other_hreadyout = 1'b1;
    end else if (other_left < 0) begin
      other_hreadyout = ($urandom % 256) >= other_waits;
    end else begin
      other_hreadyout = other_left == 0;
    end

    // A transfer to the other slave keeps its address phase until HREADY
    if (ahb_address_op < 0 && !other_address && ahb_head != ahb_tail &&
        (ahb_data_op < 0 || ahb_q_other[ahb_data_op] || ahb_q_pipe[ahb_head])) begin
      ahb_address_op = ahb_head;
      ahb_head++;
    end
    if (ahb_data_op >= 0 && !ahb_q_other[ahb_data_op] && ahb_q_write[ahb_data_op]) begin
      ahb_hwdata = ahb_q_data[ahb_data_op];
    end else begin
      ahb_hwdata = $urandom;
    end
    if (ahb_address_op >= 0 && ahb_q_other[ahb_address_op]) begin
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b10;
      ahb_haddr  = ahb_q_address[ahb_address_op];
      ahb_hwrite = 1'b0;
      ahb_hsize  = 3'd2;
    end else if (ahb_address_op >= 0) begin
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr  = ahb_q_address[ahb_address_op];
      ahb_hwrite = ahb_q_write[ahb_address_op];
      ahb_hsize  = ahb_q_size[ahb_address_op];
    end else if (!other_address && other_waits > 0 && 1'($urandom)) begin
      other_address = 1'b1;
      ahb_hsel      = 1'b0;
      ahb_htrans    = 2'b10;
      ahb_haddr     = 16'($urandom);
      ahb_hwrite    = 1'($urandom);
      ahb_hsize     = 3'd2;
    end else if (!other_address) begin
      // Idle transfers carry random address phases that must be ignored
      ahb_hsel   = 1'($urandom);
      ahb_htrans = 2'b00;
      ahb_haddr  = 16'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize  = 3'd2;
    end
  endtask

  task automatic sample_ahb();
    bit ready;
    bit response;
    bit this_data;

    // AMBA requires HREADYOUT high in reset. The power-on reset is given
    // RESET_EDGES edges to reach the registers from their random contents.
    // A reset asserted at the sampling instant is judged at the next sample,
    // since the slave answers it later in the same time step.
    if (!hresetn) begin
      if (!ahb_hreadyout && hcycle >= RESET_EDGES && $realtime > hresetn_fall) begin
        fail("AHB reset: hreadyout 0 while hresetn is low, expected 1");
      end
      ahb_abort(ahb_data_op);
      ahb_abort(ahb_address_op);
      ahb_data_op = -1;
      ahb_address_op = -1;
      ahb_error_first = 1'b0;
      select_next = select_reset;
      other_address = 1'b0;
      other_data = 1'b0;
      other_left = -1;
      return;
    end
    ready = ahb_hready;
    response = ahb_hresp;
    this_data = ahb_data_op >= 0 && !ahb_q_other[ahb_data_op];

    // Response rules of AHB-Lite, from the first cycle after reset
    if (!this_data) begin
      if (!ahb_hreadyout || response) begin
        fail($sformatf("AHB idle: hreadyout %0d hresp %0d, expected 1 and 0", ahb_hreadyout, response));
      end
      ahb_error_first = 1'b0;
    end else begin
      if (ready != ahb_hreadyout) begin
        fail("bench: HREADY does not follow this slave in its data phase");
      end
      if (response && ready && !ahb_error_first) begin
        fail("AHB ERROR response without its first cycle");
      end
      if (!response && ahb_error_first) begin
        fail("AHB ERROR response ended after one cycle");
      end
      if (response && ready && ahb_error_first) begin
        ahb_error_first = 1'b0;
      end else begin
        ahb_error_first = response && !ready;
      end
    end

    // The edge ends the data phase and takes the address phase
    if (ready) begin
      if (this_data) begin
        ahb_complete(ahb_data_op, response, ahb_hrdata);
      end else if (ahb_data_op >= 0) begin
        ahb_done++;
      end
      ahb_data_op = ahb_address_op;
      ahb_address_op = -1;
      select_next = ahb_hsel;
      other_data = !ahb_hsel && ahb_htrans[1];
      other_left = ahb_data_op >= 0 && ahb_q_other[ahb_data_op] ? int'(ahb_q_data[ahb_data_op]) : -1;
      other_address = 1'b0;
    end else if (other_data && other_left > 0) begin
      other_left--;
    end
  endtask

  initial begin
    wait (started);
    forever begin
      @(posedge hclk);
      hcycle++;
      #(hclk_period * 0.25);
      drive_ahb();
      #(hclk_period * 0.5);
      sample_ahb();
    end
  end

  task automatic ahb_push(input logic [127:0] command, input bit write);
    int op;
    if (ahb_tail >= MAX_AHB) begin
      fail("AHB queue overflow");
    end
    op = ahb_tail;
    ahb_q_address[op] = command[111:96];
    ahb_q_size[op]    = command[114:112];
    ahb_q_pipe[op]    = command[116];
    ahb_q_write[op]   = write;
    ahb_q_poll[op]    = 1'b0;
    ahb_q_other[op]   = 1'b0;
    ahb_q_data[op]    = command[95:64];
    ahb_q_first[op]   = command[95:64];
    ahb_q_second[op]  = command[63:32];
    ahb_q_expect[op]  = write ? int'(command[34:32]) : command[4] ? EXPECT_OKAY_OR_CUT : int'(command[1:0]);
    ahb_q_compare[op] = write ? COMPARE_EXACT : int'(command[3:2]);
    ahb_q_group[op]   = int'(command[15:8]);
    ahb_q_in_reset[op] = write ? command[37] : command[5];
    ahb_tail++;
  endtask

  // The wait states of a transfer to the other slave are held in its data field
  task automatic ahb_push_other(input int waits);
    int op;
    if (ahb_tail >= MAX_AHB) begin
      fail("AHB queue overflow");
    end
    op = ahb_tail;
    ahb_q_address[op] = 16'($urandom);
    ahb_q_pipe[op]    = 1'b0;
    ahb_q_write[op]   = 1'b0;
    ahb_q_poll[op]    = 1'b0;
    ahb_q_other[op]   = 1'b1;
    ahb_q_in_reset[op] = 1'b0;
    ahb_q_data[op]    = 32'(waits);
    ahb_tail++;
  endtask

  // ==========================================================================
  // Command interpreter
  // ==========================================================================

  task automatic core_reset(input int hold, input int item_start, input int request_start,
                            input logic [31:0] jump);
    rst_core_n = 1'b0;
    core_reset_active = 1'b1;
    reset_assert_cycle = cycle;
    sweep_active = 1'b0;
    if (jump != CONTINUE) begin
      in_drop = 1'b1;
      in_tvalid = 1'b0;
    end
    repeat (hold) @(posedge clk_core);
    #(core_period * 0.5);
    if (cycle < reset_assert_cycle + SHORT_RESET) begin
      fail("core reset held too briefly for the bench");
    end
    rst_core_n = 1'b1;
    release_cycle = cycle;
    release_time = $realtime;
    sweep_active = 1'b1;
    accepted_since_release = 1'b0;
    core_reset_active = 1'b0;
    prev_out_valid = 1'b0;
    prev_rs_valid = 1'b0;
    item_ptr = item_start;
    request_ptr = request_start;
    if (jump != CONTINUE) begin
      in_next = int'(jump);
      load_idle();
      in_drop = 1'b0;
    end
  endtask

  task automatic hclk_reset(input int hold);
    hresetn = 1'b0;
    hresetn_fall = $realtime;
    repeat (hold) @(posedge hclk);
    #(hclk_period * 0.5);
    hresetn = 1'b1;
  endtask

  // The commands after this one queue their accesses while hresetn is low.
  // The first is driven as hresetn rises, so its address phase meets the
  // first rising edge of hclk after the release.
  task automatic hclk_reset_first(input int hold);
    if (ahb_done < ahb_tail) begin
      fail("AHB accesses still pending at a first-cycle hclk reset");
    end
    hresetn = 1'b0;
    hresetn_fall = $realtime;
    fork
      begin
        repeat (hold) @(posedge hclk);
        #(hclk_period * 0.5);
        if (ahb_head == ahb_tail) begin
          fail("no AHB access queued for the first cycle after the hclk reset");
        end
        hresetn = 1'b1;
        drive_ahb();
      end
    join_none
  endtask

  // hresetn changes just after an hclk edge, as the system releases it. A
  // release drives the first queued access for the next edge.
  task automatic hresetn_edge(input bit level);
    if (!level && ahb_done < ahb_tail) begin
      fail("AHB accesses still pending as hresetn falls");
    end
    @(posedge hclk);
    #0.1;
    if (level && ahb_head == ahb_tail) begin
      fail("no AHB access queued for the first cycle after the hclk reset");
    end
    hresetn = level;
    if (!level) hresetn_fall = $realtime;
  endtask

  // A core reset pulse shorter than a cycle with nothing in flight. The
  // synchronizer stretches it, so in_tready must fall and stay low for the
  // sweep.
  task automatic core_pulse(input int width_ps);
    longint pulse_cycle;
    if (in_next < send_limit) begin
      fail("core reset pulse with input words still to send");
    end
    pulse_cycle = cycle;
    rst_core_n = 1'b0;
    #(real'(width_ps) / 1000.0);
    rst_core_n = 1'b1;
    repeat (RESET_EDGES + 2) @(posedge clk_core);
    #(core_period * 0.9);
    if (last_in_tready) begin
      fail($sformatf("in_tready high %0d cycles after a core reset pulse", RESET_EDGES + 2));
    end
    wait (last_in_tready);
    if (cycle < pulse_cycle + SWEEP_CYCLES) begin
      fail($sformatf("in_tready rose %0d cycles after a core reset pulse, inside the sweep", cycle - pulse_cycle));
    end
  endtask

  // Entries of the item range left within the bound after their last word
  task automatic check_latency(input int first, input int last, input int bound);
    int     worst;
    int     best;
    int     count;
    longint latency;
    worst = 0;
    best = 1 << 30;
    count = 0;
    for (int k = first; k <= last; k++) begin
      if (item_mem[k][256] && !item_mem[k][257]) begin
        latency = item_edge[k] - in_edge[int'(item_mem[k][311:288])];
        if (latency > worst) worst = int'(latency);
        if (latency < best) best = int'(latency);
        count++;
      end
    end
    $display("NOTE latency %0d to %0d cycles over %0d entries of items %0d to %0d", best, worst, count,
             first, last);
    if (count == 0) begin
      fail($sformatf("no entry among items %0d to %0d", first, last));
    end
    if (worst > bound) begin
      fail($sformatf("entries of items %0d to %0d left up to %0d cycles after their last word, bound %0d",
                     first, last, worst, bound));
    end
  endtask

  task automatic wait_ready();
    int op;
    int polls;
    polls = 0;
    forever begin
      op = ahb_tail;
      ahb_q_address[op] = 16'h0004;
      ahb_q_size[op] = 3'd2;
      ahb_q_pipe[op] = 1'b0;
      ahb_q_write[op] = 1'b0;
      ahb_q_poll[op] = 1'b1;
      ahb_q_other[op] = 1'b0;
      ahb_q_expect[op] = EXPECT_EITHER;
      ahb_q_in_reset[op] = 1'b0;
      ahb_tail++;
      wait (ahb_done > op);
      if (!ahb_last_response && ahb_last_rdata[0]) begin
        if ($realtime < release_time + SWEEP_CYCLES * core_period) begin
          fail("STATUS reports the core ready before its sweep can have ended");
        end
        return;
      end
      polls++;
      if (polls > 400) begin
        fail("STATUS never reported the core ready");
      end
      repeat (4) @(posedge hclk);
    end
  endtask

  task automatic report_figures();
    int     entries;
    int     descriptors;
    longint span;
    real    rate;
    if (figure_first < 0) return;
    entries = 0;
    descriptors = 0;
    for (int k = figure_first; k <= figure_last; k++) begin
      if (!item_mem[k][257]) begin
        if (item_mem[k][256]) entries++;
        else descriptors++;
      end
    end
    span = item_edge[figure_last] - item_edge[figure_first] + 1;
    rate = CORE_MHZ * entries / real'(span - descriptors);
    $display("FIGURE mentries_per_s %0.1f", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("NOTE %0d entries in %0d entry-word cycles; latency %0d to %0d cycles over %0d entries",
             entries, span - descriptors, latency_min, latency_max, latency_count);
    if (latency_count > 0 && (latency_min != MIN_LATENCY || latency_max != MIN_LATENCY)) begin
      fail($sformatf("conflict-free entries left after %0d to %0d cycles, expected C%0d",
                     latency_min, latency_max, MIN_LATENCY));
    end
    if (rate < 1611.0) begin
      fail($sformatf("sustained rate %0.1f M entries/s, below two entries a cycle", rate));
    end
  endtask

  task automatic run_commands();
    logic [127:0] command;
    logic [23:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [31:0]  d;
    for (command_index = 2; command_index < n_commands && !passed; command_index++) begin
      command = command_mem[command_index];
      command_op = command[127:120];
      a = command[119:96];
      b = command[95:64];
      c = command[63:32];
      d = command[31:0];
      case (command_op)
        OP_SEND:            send_limit = int'(a);
        OP_WAIT_IN:         wait (in_next >= int'(a));
        OP_WAIT_OUT:        wait (item_ptr >= int'(a));
        OP_WAIT_RS:         wait (request_ptr >= int'(a));
        OP_WAIT_CYCLES:     repeat (int'(a)) @(posedge clk_core);
        OP_WAIT_HCLK:       repeat (int'(a)) @(posedge hclk);
        OP_WAIT_PS:         #(real'(a) / 1000.0);
        OP_AHB_WRITE:       ahb_push(command, 1'b1);
        OP_AHB_READ:        ahb_push(command, 1'b0);
        OP_AHB_SYNC:        wait (ahb_done >= ahb_tail);
        OP_WAIT_AHB_ADDR:   wait (ahb_address_op == ahb_tail - 1 || ahb_data_op == ahb_tail - 1);
        OP_WAIT_AHB_DATA:   wait (ahb_data_op == ahb_tail - 1);
        OP_OUT_READY: begin
          out_mode = int'(a);
          out_first = int'(b);
          out_second = int'(c);
          out_count = 0;
        end
        OP_RS_READY: begin
          rs_mode = int'(a);
          rs_first_param = int'(b);
          rs_second_param = int'(c);
          rs_count = 0;
        end
        OP_CORE_RESET:      core_reset(int'(a), int'(b), int'(c), d);
        OP_HCLK_RESET:      if (b[0]) hclk_reset_first(int'(a)); else hclk_reset(int'(a));
        OP_CHECK_IN_TREADY: if (last_in_tready != a[0]) fail($sformatf("in_tready %0d, expected %0d", last_in_tready, a[0]));
        OP_CHECK_RS_VALID:  if (last_rs_valid != a[0]) fail($sformatf("rs_valid %0d, expected %0d", last_rs_valid, a[0]));
        OP_WAIT_READY:      wait_ready();
        OP_FIGURES: begin
          figure_first = int'(a);
          figure_last = int'(b);
          report_figures();
        end
        OP_STALL_START: begin
          stall_active = 1'b1;
          stall_offered = 0;
          stall_held = 0;
        end
        OP_STALL_REPORT: begin
          // The two last range reads are the conflict counter before and after the phase
          stall_active = 1'b0;
          $display("STALL input held in %0d of %0d offered cycles (%0.2f%%)", stall_held, stall_offered,
                   stall_offered > 0 ? 100.0 * stall_held / stall_offered : 0.0);
          $display("STALL %0d issue cycles lost to bank conflicts over %0d entries (%0.2f per 100 entries)",
                   range_last - range_before, a, a > 0 ? 100.0 * (range_last - range_before) / a : 0.0);
        end
        OP_OTHER_SLAVE: begin
          other_waits = int'(a);
          select_reset = b[0];
        end
        OP_AHB_OTHER:       ahb_push_other(int'(a));
        OP_LATENCY_BOUND:   check_latency(int'(a), int'(b), int'(c));
        OP_WAIT_HELD: begin
          held_seen = 1'b0;
          wait (held_seen);
          $display("NOTE input held at word %0d", in_next);
        end
        OP_HRESETN_EDGE:    hresetn_edge(a[0]);
        OP_CORE_PULSE:      core_pulse(int'(a));
        OP_RATE: begin
          rate_first = int'(a);
          rate_last = int'(b);
        end
        OP_DONE: begin
          wait (in_next >= n_words && item_ptr >= n_items && request_ptr >= n_requests);
          wait (ahb_done >= ahb_tail);
          repeat (int'(a)) @(posedge clk_core);
        end
        OP_END: begin
          if (ahb_cut > 0) $display("NOTE %0d AHB accesses cut by hresetn", ahb_cut);
          $display("NOTE %s: every check passed", test);
          $display("BENCH PASS");
          passed = 1'b1;
        end
        default: fail($sformatf("unknown command 0x%02h", command_op));
      endcase
    end
    if (!passed) begin
      fail("command list ended without its END command");
    end
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    string path;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    trace = $test$plusargs("trace");
    for (int k = 0; k < MAX_WORDS; k++) in_edge[k] = -1;
    for (int k = 0; k < MAX_ITEMS; k++) item_edge[k] = -1;
    for (int k = 0; k < GROUPS; k++) begin
      group_last[k] = 0;
      group_choice[k] = -1;
    end
    for (int k = 0; k < 4; k++) pt_history[k] = '0;
    for (int k = 0; k < MAX_COMMANDS; k++) command_mem[k] = '0;

    path = {cases, "/", test};
    $readmemh({path, ".cmd.hex"}, command_mem);
    if (command_mem[0][127:120] != OP_HEADER || command_mem[0][119:96] != MAGIC ||
        command_mem[1][127:120] != OP_WATCHDOG) begin
      fail($sformatf("no valid command file at %s.cmd.hex", path));
    end
    n_words    = int'(command_mem[0][95:64]);
    n_items    = int'(command_mem[0][63:32]);
    n_requests = int'(command_mem[0][31:0]);
    watchdog   = longint'(command_mem[1][119:96]);
    for (int k = 2; k < MAX_COMMANDS; k++) begin
      if (command_mem[k][127:120] != 8'h00) n_commands = k + 1;
    end
    $readmemh({path, ".in.hex"}, word_mem);
    $readmemh({path, ".out.hex"}, item_mem);
    $readmemh({path, ".rs.hex"}, request_mem);
    $display("NOTE %s: %0d input words, %0d output items, %0d requests, %0d commands, clk_core %0.4f ns",
             test, n_words, n_items, n_requests, n_commands, core_period);
    load_idle();

    // Power-on reset of both domains
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    started = 1'b1;
    fork
      begin
        repeat (8) @(posedge hclk);
        #(hclk_period * 0.5);
        hresetn = 1'b1;
      end
      begin
        repeat (16) @(posedge clk_core);
        #(core_period * 0.5);
        rst_core_n = 1'b1;
        release_cycle = cycle;
        release_time = $realtime;
        sweep_active = 1'b1;
        core_reset_active = 1'b0;
        powering_up = 1'b0;
      end
    join
    run_commands();
    $finish;
  end

endmodule
