// ----------------------------------------------------------------------------
// mqd_seq_tracker_tb.sv  Sequence tracker unit testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mqd_seq_tracker_tb;

  import mqd_pkg::*;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  logic        header_load;
  logic [7:0]  load_session;
  logic        s1_valid_reg;
  logic        s1_valid;
  logic        s1_ready;
  logic        s1_reads;
  logic        s1_header;
  logic [7:0]  s1_session;
  logic [63:0] s1_seq;
  logic        header_hold;
  logic        quote_hold;
  logic        decision_valid;
  decision_t   decision;
  logic        rs_valid;
  logic        rs_ready;
  logic [7:0]  rs_session;
  logic [63:0] rs_first;
  logic [63:0] rs_last;
  logic        table_request;
  logic        table_write;
  logic [7:0]  table_session;
  logic [63:0] table_write_data;
  logic        table_done;
  logic [63:0] table_read_data;
  logic        sweep_done;
  logic        event_accepted;
  logic        event_gap;
  logic        event_duplicate;
  logic        event_closed;
  logic        event_resend;

  mqd_seq_tracker u_tracker (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (1'b0),
    .header_load      (header_load),
    .load_session     (load_session),
    .s1_present       (s1_valid_reg),
    .s1_valid         (s1_valid),
    .s1_ready         (s1_ready),
    .s1_reads         (s1_reads),
    .s1_header        (s1_header),
    .s1_session       (s1_session),
    .s1_seq           (s1_seq),
    .header_hold      (header_hold),
    .quote_hold       (quote_hold),
    .decision_valid   (decision_valid),
    .decision         (decision),
    .rs_valid         (rs_valid),
    .rs_ready         (rs_ready),
    .rs_session       (rs_session),
    .rs_first         (rs_first),
    .rs_last          (rs_last),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_session    (table_session),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .sweep_done       (sweep_done),
    .event_accepted   (event_accepted),
    .event_gap        (event_gap),
    .event_duplicate  (event_duplicate),
    .event_closed     (event_closed),
    .event_resend     (event_resend)
  );

  // As in the parser: a header enters S1 from P2 unless the buffer hold is
  // on, and a mass quote header is not offered while the queue is full
  logic        p2_valid;
  logic        p2_reads;
  logic [7:0]  p2_session;
  logic [63:0] p2_seq;
  logic        s1_free;

  assign s1_valid     = s1_valid_reg & ~(s1_reads & quote_hold);
  assign s1_free      = ~s1_valid_reg | (s1_valid & s1_ready);
  assign header_load  = p2_valid & s1_free & ~header_hold;
  assign load_session = p2_session;

  int errors = 0;

  // ==========================================================================
  // Reference
  // ==========================================================================

  // The table as the port order sees it: headers and accesses act in the
  // cycle in which they take the port.
  typedef struct packed {
    logic [7:0]  session;
    logic [63:0] first;
    logic [63:0] last;
    logic [15:0] logon;
  } request_t;

  logic [63:0] model [256];
  logic [15:0] logon_count [256];
  decision_t   expected_decisions [$];
  request_t    expected_requests [$];
  request_t    presented [$];
  logic [63:0] expected_read;
  int          headers;
  int          requests;
  int          reads;
  int          wraps = 0;
  int          write_holds = 0;
  int          queue_holds = 0;
  int          logon_waits = 0;
  int          kept_waits = 0;
  int          writes_done = 0;

  function automatic logic [63:0] next_number(input logic [63:0] number);
    return (number == '1) ? 64'd1 : number + 64'd1;
  endfunction

  always @(posedge clk) begin
    if (!reset) begin
      if (s1_valid && s1_ready && s1_header) begin
        decision_t want;
        logic [63:0] stored;
        stored = model[s1_session];
        want.expected = stored;
        if (!s1_reads) begin
          want.disposition = DISP_MALFORMED;
        end else if (stored == 0) begin
          want.disposition = DISP_CLOSED;
        end else if (s1_seq == stored) begin
          want.disposition = DISP_ACCEPTED;
          model[s1_session] = next_number(stored);
          if (stored == '1) begin
            wraps++;
          end
        end else if (s1_seq > stored) begin
          want.disposition = DISP_GAP;
          expected_requests.push_back({s1_session, stored, s1_seq, logon_count[s1_session]});
        end else begin
          want.disposition = DISP_DUPLICATE;
        end
        expected_decisions.push_back(want);
        headers++;
      end
      if (u_tracker.access_take) begin
        if (table_write) begin
          model[table_session] = table_write_data;
          if (table_write_data != 0) begin
            logon_count[table_session]++;
          end
        end else begin
          expected_read = model[table_session];
        end
      end
    end
  end

  // Decisions, requests and reads against the reference
  always @(posedge clk) begin
    if (!reset) begin
      if (decision_valid) begin
        decision_t want;
        want = expected_decisions.pop_front();
        if (decision !== want) begin
          $display("ERROR: decision %0d/%h, expected %0d/%h", decision.disposition, decision.expected,
                   want.disposition, want.expected);
          errors++;
        end
      end
      if (rs_valid && rs_ready) begin
        request_t want;
        want = expected_requests.pop_front();
        if (rs_session !== want.session || rs_first !== want.first || rs_last !== want.last) begin
          $display("ERROR: request %h %h..%h, expected %h %h..%h", rs_session, rs_first, rs_last,
                   want.session, want.first, want.last);
          errors++;
        end
        if (want.logon != logon_count[want.session]) begin
          $display("ERROR: request %h %h..%h of logon %0d presented after logon %0d", want.session,
                   want.first, want.last, want.logon, logon_count[want.session]);
          errors++;
        end
        presented.push_back({rs_session, rs_first, rs_last, want.logon});
        requests++;
      end
      if (table_done && table_write) begin
        writes_done++;
      end
      if (table_done && !table_write) begin
        if (table_read_data !== expected_read) begin
          $display("ERROR: table read %h, expected %h", table_read_data, expected_read);
          errors++;
        end
        reads++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int  ready_percent = 100;
  int  rs_percent = 100;
  int  access_percent = 0;
  int  sessions = 4;
  int  quote_percent = 95;
  int  gap_percent = 10;
  bit  traffic = 1'b0;
  int  offered;
  int  moved;

  // Directed mass quote headers, session and number
  logic [71:0] script [$];

  // Headers in P2, then in S1 until they move
  always @(posedge clk) begin
    if (reset) begin
      s1_valid_reg <= 1'b0;
      p2_valid     <= 1'b0;
    end else begin
      if (s1_free) begin
        s1_valid_reg <= header_load;
        s1_header    <= 1'b1;
        s1_reads     <= p2_reads;
        s1_session   <= p2_session;
        s1_seq       <= p2_seq;
      end
      if (!p2_valid || header_load) begin
        if (traffic) begin
          logic [7:0]  session;
          logic [63:0] number;
          session = 8'($urandom_range(0, sessions - 1));
          number  = model[session];
          case ($urandom_range(0, 99) < gap_percent ? $urandom_range(0, 2) : 3)
            0: number = number + 64'($urandom_range(1, 3));
            1: number = number - 64'($urandom_range(1, 3));
            2: number = 64'($urandom);
            default: begin
            end
          endcase
          p2_valid   <= 1'b1;
          p2_reads   <= $urandom_range(1, 100) <= quote_percent;
          p2_session <= session;
          p2_seq     <= number;
          offered++;
        end else if (script.size() > 0) begin
          logic [71:0] scripted;
          scripted = script.pop_front();
          p2_valid   <= 1'b1;
          p2_reads   <= 1'b1;
          p2_session <= scripted[71:64];
          p2_seq     <= scripted[63:0];
          offered++;
        end else begin
          p2_valid <= 1'b0;
        end
      end
    end
    s1_ready <= $urandom_range(1, 100) <= ready_percent;
    rs_ready <= $urandom_range(1, 100) <= rs_percent;
  end

  always @(posedge clk) begin
    if (s1_valid && s1_ready) begin
      moved++;
    end
    if (!reset && p2_valid && header_hold) begin
      write_holds++;
    end
    if (!reset && s1_valid_reg && s1_reads && quote_hold) begin
      queue_holds++;
    end
    if (!reset && table_request && !u_tracker.access_taken && table_write && table_write_data != 0) begin
      foreach (expected_requests[i]) begin
        if (expected_requests[i].session == table_session) begin
          logon_waits++;
          break;
        end
      end
    end
    if (!reset && s1_valid_reg && !(s1_valid && s1_ready) && u_tracker.drain &&
        u_tracker.buffer.session == s1_session) begin
      kept_waits++;
    end
  end

  // AHB table accesses, one at a time, level until done. Logons queued by
  // the sequence go first.
  logic [71:0] logons [$];

  always @(posedge clk) begin
    if (reset) begin
      table_request <= 1'b0;
    end else if (table_request) begin
      if (table_done) begin
        table_request <= 1'b0;
      end
    end else if (logons.size() > 0) begin
      logic [71:0] logon_entry;
      logon_entry = logons.pop_front();
      table_request    <= 1'b1;
      table_write      <= 1'b1;
      table_session    <= logon_entry[71:64];
      table_write_data <= logon_entry[63:0];
    end else if (traffic && sweep_done && $urandom_range(1, 100) <= access_percent) begin
      table_request    <= 1'b1;
      table_write      <= $urandom_range(0, 1);
      table_session    <= 8'($urandom_range(0, sessions - 1));
      table_write_data <= ($urandom_range(0, 4) == 0) ? 64'd0 : 64'($urandom_range(1, 20));
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run_phase(input int cycles);
    traffic = 1'b1;
    repeat (cycles) @(posedge clk);
    traffic = 1'b0;
    while (p2_valid || s1_valid_reg || table_request) begin
      @(posedge clk);
    end
    rs_percent = 100;
    repeat (20) @(posedge clk);
  endtask

  task automatic logon(input int session, input logic [63:0] number);
    logons.push_back({8'(session), number});
    while (logons.size() > 0 || table_request) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

  task automatic send(input int session, input logic [63:0] number);
    script.push_back({8'(session), number});
  endtask

  task automatic settle();
    while (script.size() > 0 || p2_valid || s1_valid_reg) begin
      @(posedge clk);
    end
  endtask

  // Queue an AHB table write without waiting for it
  task automatic post_write(input int session, input logic [63:0] number);
    logons.push_back({8'(session), number});
    repeat (3) @(posedge clk);
  endtask

  task automatic finish_write(input int limit, input string what);
    int count;
    count = 0;
    while (logons.size() > 0 || table_request) begin
      if (count == limit) begin
        $display("ERROR: %s", what);
        errors++;
        break;
      end
      count++;
      @(posedge clk);
    end
  endtask

  task automatic check_request(input int index, input int session, input logic [63:0] first,
                               input logic [63:0] last);
    if (index >= presented.size()) begin
      $display("ERROR: request %0d (%0d, %0d, %0d) not presented", index, session, first, last);
      errors++;
    end else if (presented[index].session != 8'(session) || presented[index].first != first ||
                 presented[index].last != last) begin
      $display("ERROR: request %0d is (%0d, %0d, %0d), expected (%0d, %0d, %0d)", index,
               presented[index].session, presented[index].first, presented[index].last, session, first, last);
      errors++;
    end
  endtask

  // The write must still be waiting after the given number of cycles
  task automatic check_waiting(input int cycles, input int done_before, input int headers_before,
                               input string what);
    repeat (cycles) @(posedge clk);
    if (writes_done != done_before || headers != headers_before || !rs_valid) begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  int seed;
  int rate_start;
  int mark;
  int done_mark;
  int header_mark;
  int kept_mark;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int i = 0; i < 256; i++) begin
      model[i]       = '0;
      logon_count[i] = '0;
    end
    headers  = 0;
    requests = 0;
    reads    = 0;
    offered  = 0;
    moved    = 0;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    while (!sweep_done) begin
      @(posedge clk);
    end

    // Closed sessions
    run_phase(50);

    // ------------------------------------------------------------------------
    // Logon with a request of the previous logon queued
    // ------------------------------------------------------------------------

    // Request (0, 1, 2) waits on rs_ready low. The second logon must wait for
    // it, with the header sent meanwhile held until the logon is done.
    logon(0, 64'd1);
    rs_percent = 0;
    repeat (2) @(posedge clk);
    mark = presented.size();
    send(0, 64'd2);
    settle();
    done_mark   = writes_done;
    header_mark = headers;
    post_write(0, 64'd1);
    send(0, 64'd5);
    check_waiting(30, done_mark, header_mark, "logon done, or header taken, with a request of the old logon queued");
    rs_percent = 100;
    finish_write(50, "logon still waiting after the resend queue drained");
    settle();
    repeat (10) @(posedge clk);
    check_request(mark, 0, 64'd1, 64'd2);
    check_request(mark + 1, 0, 64'd1, 64'd5);

    // ------------------------------------------------------------------------
    // Close between two logons
    // ------------------------------------------------------------------------

    // The close is done at once and its session's request stays queued. The
    // next logon waits until that request is presented.
    logon(0, 64'd1);
    rs_percent = 0;
    repeat (2) @(posedge clk);
    mark = presented.size();
    send(0, 64'd3);
    settle();
    done_mark = writes_done;
    post_write(0, 64'd0);
    finish_write(20, "close waited for the resend queue");
    if (presented.size() != mark || !rs_valid) begin
      $display("ERROR: request of a closed session not kept");
      errors++;
    end
    done_mark   = writes_done;
    header_mark = headers;
    post_write(0, 64'd7);
    send(0, 64'd9);
    check_waiting(30, done_mark, header_mark, "logon after a close done with a request of the old logon queued");
    rs_percent = 100;
    finish_write(50, "logon after a close still waiting after the resend queue drained");
    settle();
    repeat (10) @(posedge clk);
    check_request(mark, 0, 64'd1, 64'd3);
    check_request(mark + 1, 0, 64'd7, 64'd9);

    // ------------------------------------------------------------------------
    // Number kept while a header waits
    // ------------------------------------------------------------------------

    // Four requests of session 1 fill the queue, then 0/1 and 0/3 arrive.
    // The fifth request must start at 2, the number after 0/1.
    logon(0, 64'd1);
    logon(1, 64'd1);
    rs_percent = 0;
    repeat (2) @(posedge clk);
    mark = presented.size();
    for (int k = 0; k < 4; k++) begin
      send(1, 64'd3);
    end
    send(0, 64'd1);
    send(0, 64'd3);
    while (script.size() > 0) begin
      @(posedge clk);
    end
    repeat (6) @(posedge clk);
    rs_percent = 100;
    settle();
    repeat (10) @(posedge clk);
    check_request(mark + 4, 0, 64'd2, 64'd3);

    // The fourth request of session 1 comes between 0/1 and 0/3, so 0/3
    // waits on the full queue with its number in the write buffer, which
    // drains during the wait.
    logon(0, 64'd1);
    logon(1, 64'd1);
    rs_percent = 0;
    repeat (2) @(posedge clk);
    mark      = presented.size();
    kept_mark = kept_waits;
    for (int k = 0; k < 3; k++) begin
      send(1, 64'd3);
    end
    send(0, 64'd1);
    send(1, 64'd3);
    send(0, 64'd3);
    while (script.size() > 0) begin
      @(posedge clk);
    end
    repeat (6) @(posedge clk);
    rs_percent = 100;
    settle();
    repeat (10) @(posedge clk);
    check_request(mark + 4, 0, 64'd2, 64'd3);
    if (kept_waits == kept_mark) begin
      $display("ERROR: no header waited while the buffer drained its session");
      errors++;
    end

    // Logons and traffic with gaps and duplicates
    for (int s = 0; s < 4; s++) begin
      logon(s, 64'(s + 1));
    end
    run_phase(2000);

    // Stalls everywhere, queue held full, logons and reads racing headers
    ready_percent  = 60;
    rs_percent     = 20;
    access_percent = 20;
    gap_percent    = 40;
    run_phase(3000);

    // Many sessions, mostly accepted, and the wrap past 2^64 - 1
    ready_percent  = 100;
    rs_percent     = 100;
    access_percent = 0;
    gap_percent    = 5;
    sessions       = 16;
    logon(5, 64'hffff_ffff_ffff_fffe);
    logon(6, 64'hffff_ffff_ffff_ffff);
    run_phase(2000);

    // Header-only rate: one session runs at full rate, two alternate at half
    gap_percent = 0;
    sessions    = 1;
    rate_start  = moved;
    run_phase(200);
    if (moved - rate_start < 190) begin
      $display("ERROR: one session moved %0d headers in 200 cycles", moved - rate_start);
      errors++;
    end
    sessions   = 2;
    rate_start = moved;
    run_phase(200);
    if (moved - rate_start < 95) begin
      $display("ERROR: two sessions moved %0d headers in 200 cycles", moved - rate_start);
      errors++;
    end

    if (expected_decisions.size() != 0 || expected_requests.size() != 0) begin
      $display("ERROR: %0d decisions and %0d requests missing", expected_decisions.size(),
               expected_requests.size());
      errors++;
    end
    if (wraps == 0 || write_holds == 0 || queue_holds == 0 || logon_waits == 0) begin
      $display("ERROR: not reached: %0d wraps, %0d buffer holds, %0d queue holds, %0d logon waits", wraps,
               write_holds, queue_holds, logon_waits);
      errors++;
    end
    $display("tracker: %0d headers, %0d requests, %0d reads, %0d wraps, %0d buffer holds, %0d queue holds, %0d logon waits",
             headers, requests, reads, wraps, write_holds, queue_holds, logon_waits);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
